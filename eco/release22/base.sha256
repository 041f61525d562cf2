# final DEFs of release 2.1 (0661c9e8dd813776bcc22b246f06f89f1cf41737), written by scripts/base_hashes.py write
# from a clean checkout of that commit with an empty build folder
e5aa2ad23ac99c355af77f4806dcd10da28d549752a945927b79356c01721819  lpm_slice
38dcbaf47fae0565d69e609f977407db5fd25a972399ea6d255e0c1e4a6ca971  kelpfish_lpm
d01f8341307835e4d360298d4392b886b7eac77c78692007a73450cd46dc5124  lpm_slice8
e17d69daeb5df6351da33a3365a3fe2a4dbf4ca68779fa4b724690b19486f75f  kelpfish_lpm8
