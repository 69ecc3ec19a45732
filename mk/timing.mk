# Timing checks of our own on the final layouts, beside the sign-off
.PHONY: timing-checks flat-checks flat-timing shift-stagger clock-slew hold-buffers

# OpenSTA sessions run one after the other on four threads each, on each
# corner's parasitics as the final stage scaled them, as sign-off does.
# Extra options go in TIMING_ARGS.
TIMING_ARGS ?=
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --threads 4 --top-spef 'build/top/final_{corner}.spef' \
  --head-spef 'build/head/final_{corner}.spef' $(TIMING_ARGS)

CHECKS += timing-checks
timing-checks: flat-checks hold-buffers

# Flat timing, shift stagger and clock-tree slew from one set of sessions
flat-checks:
	$(FLAT_TIMING)

flat-timing:
	$(FLAT_TIMING) --checks timing

shift-stagger:
	$(FLAT_TIMING) --checks stagger

clock-slew:
	$(FLAT_TIMING) --checks clock_slew

hold-buffers:
	$(PYTHON) scripts/hold_buffers.py
