# SHA-256 of the final DEFs, written by scripts/def_hashes.py in a checkout of 37242e62aadcb2166acc91faa4ffc2c43c63d035
870eab97f7151f0276f4aa025da3097ab5ccd20f9ec3d59e3a3ae37ad26521b6  lpm_slice
fbaec33718497f0652a3e09cbe72a4230d074151330fef236026e1e818e28000  lpm_slice8
66bc268eccaa3f5eb106eb0c52743a27585c46318def838d44cbf3fa63b79c7b  kelpfish_lpm
9e316e72edb851903356f7da35451c87212bd6734b26900cc9acb57c62394955  kelpfish_lpm8
