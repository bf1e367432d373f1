3ef533e51b274daeef08599e66e9509a1dff93a5531e69409dea05476e59c5d8  build/pnr/7_eco.def
