7a801b2c654448134254c2c43765f59c6839f9dab14e57ccb7803ad6d1cd8481  6_eco.odb
797db86aa11f20ab7c0d078dfd1914646ce0623267ddb296212c6f3c7a48ab84  6_eco.gds
