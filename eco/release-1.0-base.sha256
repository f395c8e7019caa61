6349534d654b7b4a6d5378a2f89ba15c909e8a6051822f7ebbbfd790fac74d4c  build/flow/results/ihp-sg13g2/psch/base/6_final.v
