# Clock gate cell for the multiclock model

read_slang {model} --top sg13g2_slgcp_1
proc
peepopt -formalclk
opt_clean
write_json cell_raw.json
