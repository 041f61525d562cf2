# SHA-256 of the final DEFs, written by scripts/def_hashes.py in a checkout of 43a795e933e2cfe03e149b6ebcde0fe4b3f33f1e
870eab97f7151f0276f4aa025da3097ab5ccd20f9ec3d59e3a3ae37ad26521b6  lpm_slice
fbaec33718497f0652a3e09cbe72a4230d074151330fef236026e1e818e28000  lpm_slice8
15274e7a76a1ab2e30d5a78e0d965af5850e4e8127a1982c42ac150591d8dcc0  kelpfish_lpm
f113c02c6c2b6518c670146fd158816c306fbd2e47777097c820c20ffcd0650e  kelpfish_lpm8
