983d203be23ad4ee66e38df31730033f2bb67927ef2ec4b88bea099b0933ee13  build/pnr/7_eco.def
