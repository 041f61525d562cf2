# SHA-256 of the final DEFs, written by scripts/def_hashes.py in a checkout of 2a125d6be6ef54c4684706bfb9ab07373de5a493
870eab97f7151f0276f4aa025da3097ab5ccd20f9ec3d59e3a3ae37ad26521b6  lpm_slice
fbaec33718497f0652a3e09cbe72a4230d074151330fef236026e1e818e28000  lpm_slice8
5ab2f02282c757b96263c6f467b6cc83fa1488d297d912b26ded2fe04b0588d8  kelpfish_lpm
f2c51fdc7943437520dc1461fbe5093e9874cbf85204f18a8d17f33df78f0751  kelpfish_lpm8
