# LONG WIRES
# Runs after the resizer's repair of the global placement (POST_RESIZE_TCL).
# Strip nets of the port registers, the FIFOs and the shared units run up to
# 2.6 mm, and the repair leaves many of them to one buffer, since a strong
# driver keeps such a wire inside the slew limit. The detailed router's last
# passes ("guides tiles") build their work areas from the guides of the nets
# that still have violations, and on such nets they sat on one worker for
# long: in run44 (T1), the sixth pass started with 61 violations
# in the register bank, five of them on u_port0/net9703, 2.56 mm long, and
# ran on one thread (run44; run42's 40-minute and 20-minute passes and
# run43's 33-minute pass in the electrical ECO were the same kind of pass).
# Every signal net is therefore buffered to at most MAX_WIRE_LENGTH um, which
# bounds the guides that such a pass can span.
set before [llength [[ord::get_db_block] getInsts]]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
puts "long wires: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added for wires of at most $::env(MAX_WIRE_LENGTH) um"
