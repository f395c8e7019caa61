5252e0929e13c1b937091edf15b210f492f293512090073899be79890ad8adc4  build/flow-deep/results/ihp-sg13g2/psch/deep/6_final.v
0face4bb8ab40e607cc37cf53bdb3f33aca4402324d625fc35b984f70ea5b1ac  build/flow-deep/results/ihp-sg13g2/psch/deep/6_final.def
