7a801b2c654448134254c2c43765f59c6839f9dab14e57ccb7803ad6d1cd8481  6_eco.odb
797db86aa11f20ab7c0d078dfd1914646ce0623267ddb296212c6f3c7a48ab84  6_eco.gds
f58f0730cb8acb94da317a5ecbc34b08766575547f3e96061a89b54d14cf5176  6_eco.v
75afdb279eaea7ea7714dc8ff7b231c439176210ab7eb510b9467e4e5c801bb6  6_eco.def
01018b84b0811a8519996e8fb5339d157feb0b0470233154c81ca84657b97e01  6_eco.spef
c6ad902ab33ace27f6bb4264841054a8efa29b3ff65333e06330f61b14eb64b2  6_eco.sdc
c67ea8f96993746e252f3a824dffc27114ede13b19ceaa00dfee3beb365c4724  reports/scan_chains.txt
