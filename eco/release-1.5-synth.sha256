ca33300bb3515f5e3dbc578e7ab8e37c6668e92d2552894089d3a727bb0c4f12  build/lp/synth/psch.v
