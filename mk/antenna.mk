# Antenna ratios of both final layouts with the macros' metal and gates,
# which the sign-off command's antenna check does not see. Fails when a
# layout is missing rather than build it.
.PHONY: antenna-gds

ANTENNA_THREADS := 4

CHECKS += antenna-gds

antenna-gds:
	mkdir -p build/checks/antenna
	$(PYTHON) scripts/antenna_gds.py --threads $(ANTENNA_THREADS) --out build/checks/antenna \
	  --report build/checks/antenna_gds.rpt head=build/head/final.gds top=build/top/final.gds \
	  --odb ssv_head=build/head/final.odb --odb ssv_top=build/top/final.odb \
	  2>&1 | tee build/checks/antenna/antenna_gds.log
