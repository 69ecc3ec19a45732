# Antenna ratios of each final layout with the macros' metal and gates,
# which the sign-off command's antenna check does not see. Each fails when
# its layout is missing rather than build it.
.PHONY: antenna-gds antenna-gds-head antenna-gds-top

ANTENNA_THREADS := 4

CHECKS += antenna-gds-head antenna-gds-top
antenna-gds: antenna-gds-head antenna-gds-top

antenna-gds-head:
	mkdir -p build/checks/antenna/head
	$(PYTHON) scripts/antenna_gds.py --threads $(ANTENNA_THREADS) --out build/checks/antenna/head \
	  --report build/checks/antenna_gds_head.rpt head=build/head/final.gds \
	  --odb ssv_head=build/head/final.odb 2>&1 | tee build/checks/antenna/head/antenna_gds.log

# Gates inside the heads are reported in the head's cell
antenna-gds-top:
	mkdir -p build/checks/antenna/top
	$(PYTHON) scripts/antenna_gds.py --threads $(ANTENNA_THREADS) --out build/checks/antenna/top \
	  --report build/checks/antenna_gds_top.rpt top=build/top/final.gds \
	  --odb ssv_top=build/top/final.odb --odb ssv_head=build/head/final.odb \
	  2>&1 | tee build/checks/antenna/top/antenna_gds.log
