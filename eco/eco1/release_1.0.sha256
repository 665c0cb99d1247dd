# sha256sum of the DEFs of release 1.0 (v1.0), from its clean make signoff; scripts/eco.mk checks the rebuilt ones
de9f8f9c8907dbf51ee2d7809529cf016eb914c06887b94a5f5977fe9c962c71  build/orfs/results/asap7/lpm_slice/base/6_final.def
5dd8867bd8b6ed5eebaa25c4535b66c7a9e66de5f2a3a6a4d67933af527f4eed  build/orfs/results/asap7/lpm_top/base/6_final.def
78f58e1eab2452b9b37b1276d883fb0f336c06677c6eaa4b1930b59b51dacae5  build/orfs/results/asap7/lpm_top/narrow/6_final.def
