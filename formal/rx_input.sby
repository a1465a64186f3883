[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 12
cover: mode cover
cover: depth 20

[engines]
prove: smtbmc yices
cover: smtbmc yices

[script]
read_slang -D FORMAL rx_input.v rx_input_properties.sv --top rx_input
prep -top rx_input

[files]
../rtl/channel/rx_input.v
rx_input_properties.sv
