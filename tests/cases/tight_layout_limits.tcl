# Bad input for layout_figures: limits that no layout of this design can
# meet, so that every judged figure is seen to fail.
set utilization_target 30.0
set slvt_limit 1.0
set clock_insertion_budget_ps 10.0
set clock_skew_budget_ps 1.0
set macro_lead_min_ps 500.0
