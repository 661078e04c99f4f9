# ------------------------------------------------------------------------------
# tls_record_engine.flow.sdc    flow constraints, func with scan left free
# ------------------------------------------------------------------------------

# The flow reads the functional constraints with scan_en and test_mode free.
# Under case analysis buffer_ports and repair_design both skip the scan_en net,
# which then drives every scan flop unbuffered, and the shift paths get no hold
# repair. Sign-off holds both ports in each of its modes.

source $::env(TLS_FUNC_SDC)

# scan_en is left free so that its net is buffered and shift paths are repaired.
unset_case_analysis [get_ports scan_en]
# test_mode is left free together with scan_en.
unset_case_analysis [get_ports test_mode]

# scan_en changes only around shift, which runs at a tenth of the core clock,
# so its tree gets ten core cycles instead of one. Only the flow reads this:
# sign-off holds scan_en constant by case analysis in both of its modes, so no
# signed-off path depends on the multicycle. The cycles are counted on
# clk, its launching clock, also where it reaches apb_pclk flops.
set_multicycle_path 10 -setup -start -from [get_ports scan_en]
# The hold check of scan_en stays at the launching edge.
set_multicycle_path 9 -hold -start -from [get_ports scan_en]

# test_mode holds the domain resets off and is static for a whole test, so it
# gets the same ten cycles. Without them the flow repaired its paths into every
# reset (45 ps short into the APB registers), which sign-off never times.
set_multicycle_path 10 -setup -start -from [get_ports test_mode]
# The hold check of test_mode stays at the launching edge.
set_multicycle_path 9 -hold -start -from [get_ports test_mode]
