61b1ae0811df1c98ee9bd82f795a1297aabac3edf2f5f838cd43727f7a03b065  build/flow/results/ihp-sg13g2/psch/base-eco/6_final.v
ad0dfd15908911204573a85a878e5a6a11a148207a63f6957da355335bcd822c  build/flow/results/ihp-sg13g2/psch/base-eco/6_final.def
