21e8b7ac9d259358c358e01551fd10ddc036a8767e550bb1fd33b394492e46a1  build/flow/results/ihp-sg13g2/psch/fast/6_final.v
08dbac5412be1309c799c57dfef63a37fa036e6915ad1318cfd3810709476286  build/flow/results/ihp-sg13g2/psch/fast/6_final.def
