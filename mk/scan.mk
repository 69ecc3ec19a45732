# Scan shift and capture simulation of both levels on their final netlists
# and parasitics, at the slow and fast corners. Each level writes its own
# section and the target fails when either level fails or cannot run. With
# -k both levels run even when one fails, and with -j side by side.
.PHONY: scan scan-head scan-top
CHECKS += scan

scan-head: build/head/final.odb
	$(PYTHON) scripts/scan_sim.py head

scan-top: build/top/final.odb build/head/final.odb $(HEAD_VIEWS)
	$(PYTHON) scripts/scan_sim.py top

scan: scan-head scan-top
	cat build/checks/scan/head.rpt build/checks/scan/top.rpt > build/checks/scan.rpt
