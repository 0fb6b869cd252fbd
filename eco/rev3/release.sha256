d76942d1d089d308f1173bcbd7ecd10c528d83f9861fbfd167240805c790eb44  meco/embedding_cache/6_final.def
02df4c069e4640c5ff6e7ef3a7551946201cf457cf333a66401a398cb519fafc  meco/embedding_cache/6_final.v
833046063d603dce75db60428be03dc45ccfb8ce6eb8ca6cc8046e24d91537f1  meco/embedding_cache/scan_chains.rpt
8b9e17987aa9888121b371360ebdc0ee207a3625d94e1b937958471f8710b94b  spare/codebook_partition/6_final.def
29ee8b1d36683622b386e46e117baa7dc97430f5a5cd981ac5c86dc7ee14f454  spare/codebook_partition/6_final.v
ab98541a5eff99286a7524a74708f7f81b20490c4b516b8e606f3985dbfc52f2  spare/codebook_partition/scan_chains.rpt
