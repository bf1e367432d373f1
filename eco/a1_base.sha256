6a3b383d0b67e98bd033e011e3765c73e4aa163d3cfaca2019630c3d2a9a225d  build/pnr/7_eco.def
