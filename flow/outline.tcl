# written by scripts/outline.py from the synthesized netlist of the RTL freeze, commit 50ce51c
# cells 7702.5 um2, macros 12470.1 um2, at 52%
set core_width 233.064
set core_height 166.590
