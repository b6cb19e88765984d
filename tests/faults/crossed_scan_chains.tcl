set database build/flow/results/ihp-sg13g2/bbf/eco/6_final.odb
set chains build/flow/reports/ihp-sg13g2/bbf/base/scan_chains.txt

# chain order
set names [dict create]

# These first lines name release 1.1's database and must stay as they are, because the
# axis-hold ECO's verification patch retargets them to release 1.2. The fault itself is
# planted by the parameterized script in layout/, which the derivatives call directly.
source tests/faults/layout/crossed_scan_chains.tcl
