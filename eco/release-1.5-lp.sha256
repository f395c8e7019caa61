603917d51ac0bb480b384fb4b4f3b68c9641aeb6c5d4d8704dee19c5a4ae827b  build/flow-lp/results/ihp-sg13g2/psch/lp/6_final.v
1ebfa23923ece8d8833fe83c408b04058e0160d83f22783fe1d13a900ae10ac3  build/flow-lp/results/ihp-sg13g2/psch/lp/6_final.def
