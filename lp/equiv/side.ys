# One side of a unit check

# read the sources with the cut modules as black boxes, printing the syntax tree
{library}
read_json {cell}
{flat_instances}read_slang --no-implicit-memories --dump-ast {blackboxes} {sources} --top {unit}
{retype}hierarchy -check -top {unit}
proc
flatten
select -assert-none t:$mem t:$mem_v2

# turn the black-box pins into ports
write_json {side}_cut.json
{evert}
hierarchy -top {unit}
write_json {side}_ports.json
{abstract}
# make every register visible for the start state
expose -dff
rename {unit} {side}
write_json {side}.json
write_rtlil {side}.il
