# Release 1.0 (run release_v1, the build of commit 8209a33 from a clean checkout with THREADS=4).
# Made in that build's root with: sha256sum <the files below>, each named as make writes it.
# The last line is the routed top before fill, which make eco-base writes as a DEF from
# build/map_engine/5_2_route.odb and which the ECO starts from.
# make eco-check-base compares the rebuilt release 1.0 with these lines before the ECO runs.
7f113c7b44db8f2a9674fd02221ba5e71224fdd3febe68c5a23cf81521eda899  build/map_slice/1_synth.v
75965a0c8c287a30f313a738b154d77781be211a705583d4d87c0436360eb0de  build/map_slice/6_final.v
9fbf947f241ea6e2a565d39b6a07de2c94e1067c2bfddef2c761cd7744e2d5e6  build/map_slice/6_final.def
b3721a5b14f5a9d28334ffb83bde5d4897f8be1242b8ec032a4f120b8460a466  build/map_slice/6_final.gds
0d17cc001da074f574ec96fa830ba5b379d2438bcf64e8caf57d9093e64759b9  build/map_engine/1_synth.v
d1ebbac42a78000bfc754de4a3d4da6582c2c9e5df70e04c4d62f6d7485ebab2  build/map_engine/6_final.v
7817e95d5f395f1279598e063f4b19b5b30caa8107e4b256fb20f8db80d88d46  build/map_engine/6_final.def
c1a9146fad4f210a6f45f8951189e952d56e1b65df9e22f884ab2c781c1c4931  build/map_engine/6_final.gds
eece0f2dfc8132ae8b81b75452d39341c61f88e475b6c7157ccf0c7a6827cdbf  build/map_engine_eco/base/5_2_route.def
