fd68d31daf4c2c2649dded96db8e2c3cec3fa35871d2f3c129aa491794a1fb81  build/flow/results/ihp-sg13g2/psch/strip/6_final.v
