# Hand-off views against each other and against flat timing: LEF pins and
# outline against the GDS, the GDS's vias against the routed DEF, and the top
# timed with the head's views against flat timing. It reads the views, the
# top's sign-off run and the flat timing sessions, so it comes after
# timing-checks, and it fails when any of them is missing rather than build it.
.PHONY: views-check
CHECKS += views-check

views-check:
	$(PYTHON_EXE) scripts/check_views.py --build build --report build/checks/views.rpt
