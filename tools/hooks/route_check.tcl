# Check of a joined layout by laypnr's router

# Count the violations that are there
# -check_only routes nothing. It also reports opens, dead ends and wires
# that lie on their own net's wire, which a DEF joined by script can have.
detailed_route -check_only -output_drc $drc_report
