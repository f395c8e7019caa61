5019ce6657c1327b9a7125c091287e8e3bf198627f1656545f4962477b4f3412  build/flow/results/ihp-sg13g2/psch/strip-eco/6_final.v
af0229f142795cae7ddf65bf4abcdc5d5fe1b8cd6b5923bd5640b13ab5b35a47  build/flow/results/ihp-sg13g2/psch/strip-eco/6_final.def
