# ==============================================================================
# hbu_slew.sdc : slew rule of every pin, SRAM inputs included
# ==============================================================================
# The setup and hold tables of every SRAM input are characterized for an input
# transition of 9 to 227 ps, the macros' default_max_transition, which the
# timer applies to output pins alone. This limit holds every pin of the design
# to it, so that the flow's repair and sign-off's electrical check see the
# SRAM inputs too.
#
# The constraints are in picoseconds, the time unit of the first Liberty file
# read, so the limit is 227 and not 0.227 (design review, DR-27).
#
# Only the levels laid out or changed under the rule read this file: ECO 3
# (hbu_eco3) in sign-off's func and shift modes, and the deep-list derivative
# (hbu_deep) there and in its layout flow. The files that every level's flow
# reads, hbu_func.sdc and hbu_common.tcl, leave it out, since the kept layouts
# were built without it (specification, Section 23).
set_max_transition 227 [current_design]
