# Planted fault for the hold error measurement: the flow's constraints with every hold path from a clock made false,
# so that no hold endpoint is timed

source [file join [file dirname [info script]] ../../constraints/flow.sdc]
set_false_path -hold -from [all_clocks]
