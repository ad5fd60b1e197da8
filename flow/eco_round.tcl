# Clock-raise ECO round: flow/eco.tcl, with the ECO's own steps of
# flow/eco_steps.tcl (fed detoured branches) ahead of the
# round's repair_design
source flow/eco_steps.tcl
source flow/eco.tcl
