#!/usr/bin/env python3
# deliberate test bug: a plain flop added to the ECO's routed netlist on no scan chain
"""Adds one plain flop, clocked by rx_pclk and on no chain, to a routed netlist."""
import sys

path = sys.argv[1]
text = open(path).read()
end = text.rindex("endmodule")
flop = (" sg13g2_dfrbpq_1 eco1_unstitched (.CLK(rx_pclk),\n"
        "    .D(1'b0),\n"
        "    .RESET_B(1'b1),\n"
        "    .Q());\n")
open(path, "w").write(text[:end] + flop + text[end:])
print(f"unstitched_flop: eco1_unstitched added to {path}")
