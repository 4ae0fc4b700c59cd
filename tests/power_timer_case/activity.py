"""Writes the case's workload activity in the form of sign-off's activity file."""
import sys

CLOCK_PERIOD_S = 12.5e-9
GATED_SHARE = 0.03                      # of the clock's edges that the gate passes
CLOCK_RATE = 2.0 / CLOCK_PERIOD_S
GATED_RATE = GATED_SHARE * CLOCK_RATE
FREE_DATA_RATE = 1.0e7

entries = {
    "clk": (CLOCK_RATE, 0.5),
    "enable": (GATED_RATE / 2, GATED_SHARE),
    "scan_en": (0.0, 0.0),
    "u_root.A": (CLOCK_RATE, 0.5),
    "u_root.X": (CLOCK_RATE, 0.5),
    "u_gate.CLK": (CLOCK_RATE, 0.5),
    "u_gate.GATE": (GATED_RATE / 2, GATED_SHARE),
    "u_gate.SCE": (0.0, 0.0),
    # The high phase passes with each enabled edge.
    "u_gate.GCLK": (GATED_RATE, GATED_SHARE / 2),
    "u_leaf.A": (GATED_RATE, GATED_SHARE / 2),
    "u_leaf.X": (GATED_RATE, GATED_SHARE / 2),
    "u_free_flop.CLK": (CLOCK_RATE, 0.5),
    "u_free_flop.D": (FREE_DATA_RATE, 0.5),
    "u_free_flop.Q": (FREE_DATA_RATE, 0.5),
    "d[4]": (FREE_DATA_RATE, 0.5),
    "q[4]": (FREE_DATA_RATE, 0.5),
}
for index in range(4):
    flop = f"u_gated_flop{index}"
    entries[f"{flop}.CLK"] = (GATED_RATE, GATED_SHARE / 2)
    for name in (f"{flop}.D", f"{flop}.Q", f"d[{index}]", f"q[{index}]"):
        entries[name] = (GATED_RATE / 2, 0.5)

APPLY = """foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
"""

with open(sys.argv[1], "w") as output:
    for name, (density, duty) in sorted(entries.items()):
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        output.write(f'set "::so::activity({escaped})" {{{density:g} {duty:g}}}\n')
    output.write(APPLY)
