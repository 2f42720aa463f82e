# ==============================================================================
# hbu_slew.sdc : faulty slew rule, for the SRAM input slew check
# ==============================================================================
# Deliberate fault: the limit written in nanoseconds, in constraints whose
# unit is the picosecond, so the timer holds every pin to 0.227 ps (design
# review, DR-27). The check must read it back and fail.
set_max_transition 0.227 [current_design]
