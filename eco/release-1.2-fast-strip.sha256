aa0d0447b493448fe2fed81b12f194bdb476f877a80001004612713ef599b520  build/flow/results/ihp-sg13g2/psch/fast-strip/6_final.v
65ee3da464aea39c7ba055b5bb311b9f534dc84bff8b8d3ea6e441c92c3f2c02  build/flow/results/ihp-sg13g2/psch/fast-strip/6_final.def
