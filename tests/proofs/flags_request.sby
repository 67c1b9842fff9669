# ==========================================================================
# flags_request.sby  k-induction of the buffer clock request
# ==========================================================================

[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions hca_trunc_flags.v
read_verilog -sv -formal flags_request.sv
prep -top flags_request_check

[files]
hca_trunc_flags.v
flags_request.sv
