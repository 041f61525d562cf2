# SHA-256 of the final DEFs, written by scripts/def_hashes.py in a checkout of 4c024c56a37b2a3d37c7902177b98a56a537c1e4
870eab97f7151f0276f4aa025da3097ab5ccd20f9ec3d59e3a3ae37ad26521b6  lpm_slice
fbaec33718497f0652a3e09cbe72a4230d074151330fef236026e1e818e28000  lpm_slice8
06d02bcaaba580b7c17418983f5bab3cc730a0fea4dffcb0e183526b362ca706  kelpfish_lpm
e71c9cb4bc0985515c347b3675592a9263046e2a99f174045559eda273a9fdd9  kelpfish_lpm8
