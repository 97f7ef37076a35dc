# Limits of the gate split (flow/clock_gates.tcl)

set leaf_flops_max 32
set leaf_span_um 30.0
set direct_flops_max 16
set direct_span_um 20.0
set gate_leaves_max 6
set gate_span_um 70.0
# Flip-flops of the egress places, whose gates drive them directly, at most 16 within 20 um a part on an ICGx5. An
# ICGx8DC would take 32, but its enable needs 76 ps of setup at SS against about 40 ps for an ICGx5, which cost the
# egress ready 29 ps at placement in a trial.
set egress_pattern {^egress\.(output_beat|skid_beat_[01]|fault_seen)}
set egress_flops_max 16
set egress_span_um 20.0
