b71ede7934eaf453a6c948c1e93320dba36d86b03840a438ae875a32ddd578a8  build/flow-compact/results/ihp-sg13g2/psch/compact/6_final.v
9a308b8dd62c15cc136bd85adcba0a4a36a1134c030f973863e7440ceea217fb  build/flow-compact/results/ihp-sg13g2/psch/compact/6_final.def
