e6323805fcb72f3e536689997096636dcdf77625ba9155be69b0a3aee0f6b334  build/pnr/7_eco.def
