0000000000000000000000000000000000000000000000000000000000000000  6_eco.odb
0000000000000000000000000000000000000000000000000000000000000000  6_eco.gds
