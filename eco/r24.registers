# Registers whose next state the R24 patch changes (the new ones are found by name)
u_sequencer.above_known
u_sequencer.above_from[*]
