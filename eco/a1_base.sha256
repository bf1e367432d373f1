3dfe70c5acaae0274a094bc51e2a223ed50e3c047dd3d812da6072abbdbae2d8  build/pnr/7_eco.def
