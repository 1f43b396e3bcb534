# Release 1.3 (run release_v1_3c, the build of commit ab72676 from a clean checkout with THREADS=4).
# Made in that build's root with: sha256sum <the files below>, each named as make writes it.
# SPEF is left out, as in release 1.0's list (Design review, DR-26).
# make core0-check-base compares the rebuilt spare base with these lines before the 1.4 ECO runs.
5a51dcd7a4963a1caa795eea9d9f1d62a5bd4293489dbec7d09c47e395ff29f0  build/map_slice_1300_spare/1_synth.v
f0aa77fc96495a8283e759c8c9a32575ffba9e58cf9f2e2ece3e8a344e5109f9  build/map_slice_1300_spare/6_final.v
1680dcbdd6618063d9239e5107aeafb2b862e1d96a98de26fdbf7ee4da22b42b  build/map_slice_1300_spare/6_final.def
83187740224f189ac5c068fb36b2f6fad3938eef5a68aff9b40ec1a5c3ba66ef  build/map_slice_1300_spare/6_final.gds
9c62de1047808341e56f27ce2cf7f533e12b52524c087c7dd193907d78aeb810  build/map_engine_1300_spare/1_synth.v
7577da721c0f4ebe7ba967401b5833536b02c32caee4d3a3ec4a637651154528  build/map_engine_1300_spare/6_final.v
50efa14954a50f93af4ff181ebbc4cecedcebbecd6f0db0495a1ad3a1c290f0d  build/map_engine_1300_spare/6_final.def
92eb2a181d75500316148527f5dd5d8429d031f4ab7d1ed523745704db36263e  build/map_engine_1300_spare/6_final.gds
