444024aca96210445b970c97e28c53655169ca4e8474277009df2d63b7bbadc1  embedding_cache/6_final.def
885e3dd02bd7e9a656f6b53fa70b8a19e85999332ee4a7e56c8b37691184ddd7  embedding_cache/6_final.v
b31e33b2389663dc8aaa588b4a9e0262d2ffa221d1d5a53e5dafba4bb54cf21c  embedding_cache/scan_chains.rpt
de33405d0093458264427404b0ff7acc4ed11d34a9b279232f83657104745b3e  codebook_partition/6_final.def
