# ==============================================================================
# hbu_1200_func.sdc : functional mode of speed grade 1200, at 1.2 GHz
# ==============================================================================
# The constraints of hbu_func.sdc with the grade's period and link budgets: the
# two budgets of one link add up to at least the period less the setup
# uncertainty (403 + 403 >= 833 - 28 ps).
set hbu_period_ps      833
set hbu_link_budget_ps 403
source [file join [file dirname [info script]] hbu_func.sdc]
