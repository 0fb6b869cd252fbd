0b89d13201e96196d8dfa56a958bf0fa7103fd13fad9df2a3e2e7044972053b5  spare/embedding_cache/6_final.def
6a7995a6f0a6559bc2a643fb098d93805aee8bea56ecd4509244e881039ff4f3  spare/embedding_cache/6_final.v
d00797c69af6210c58208c02354f757659bcb5ee2ad11d8fa6a18f6404874a41  spare/embedding_cache/scan_chains.rpt
8b9e17987aa9888121b371360ebdc0ee207a3625d94e1b937958471f8710b94b  spare/codebook_partition/6_final.def
29ee8b1d36683622b386e46e117baa7dc97430f5a5cd981ac5c86dc7ee14f454  spare/codebook_partition/6_final.v
