563c8e5496b11abd3f51ecc1a5e545b3a9b11a44e20ddc5da1fd84e11939310d  build/flow-deep/results/ihp-sg13g2/psch/deep-eco/6_final.v
f3b16c62729f071527b7ae5775ebfba0b53ec04212104f93d160cf18692ea668  build/flow-deep/results/ihp-sg13g2/psch/deep-eco/6_final.def
