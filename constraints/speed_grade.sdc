# PIXEL PERIOD
# The speed grade's sign-off configuration gives the pixel period to every mode, and the Makefile
# passes the same value to synthesis, the layout and the own checks. A constraint file read
# without it stops here rather than timing at a guessed period.
if {![info exists ::env(PIX_PERIOD_NS)] || ![string is double -strict $::env(PIX_PERIOD_NS)]} {
    error "PIX_PERIOD_NS is not set to a number, so the speed grade's pixel period is unknown"
}
set pix_period $::env(PIX_PERIOD_NS)

# PARTITION BUDGET
# Each side of the partition boundary gets half the pixel period less the setup uncertainty,
# rounded down to 0.1 ns: 6.0 ns at 12.5 ns and 4.8 ns at 10.0 ns.
set engine_budget [expr {floor(($pix_period - 0.4) / 2.0 * 10.0 + 1.0e-6) / 10.0}]
