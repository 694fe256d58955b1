# Sign-off times each input of a gate on its own. The router by default
# slows a gate whose inputs carry one signal and switch together, which put
# 13 to 18 ps on the tile's operands setup and hold arcs.
set_joint_inputs 0
