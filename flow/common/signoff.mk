# SIGN-OFF
# Every level from the committed files to GDS, then the sign-off command on
# each level, the tile first, because the top's run needs the tile's passing
# run on the same GDS and RTL. The project's own checks and the hand-off
# views then come from the final layouts. Each step is a make target of its
# own, so a failing one shows by name; make -k runs the rest.
#
# The tile and its views are built in a make of their own, because the top's
# file lists take the tile's Liberty view only if it exists when make reads
# them. The tile's sign-off run and the top's layout then go side by side.
SIGNOFF_JOBS ?= 8
SIGNOFF_TILE_JOBS ?= 6

.PHONY: signoff signoff-tile signoff-top signoff-checks signoff-tile-run signoff-top-run

signoff-tile-run:
	signoff run signoff/cre_tile.toml -j $(SIGNOFF_TILE_JOBS) --record

signoff-top-run:
	signoff run signoff/cre_top.toml -j $(SIGNOFF_JOBS) --record

signoff-tile:
	$(MAKE) --no-print-directory final-tile views-tile abstract-tile
	$(MAKE) --no-print-directory signoff-tile-run

signoff-top:
	$(MAKE) --no-print-directory final-tile views-tile abstract-tile
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory signoff-top-run

# Utilization, channels and pin sides of both final layouts, the cell mix of
# each level and of the block, the spare cells of each level, flat timing
# across both levels, the clocks at the tile boundary, the chain flush,
# capture, four-state reset and BIST simulations on the final netlists, and
# the shift-mode power and drop.
# The clock-pin check reads the flat runs' clock reports when make starts, so
# flat timing runs in a make of its own first, and a miss there stops none of
# the others. The checks run one at a time.
signoff-checks:
	$(MAKE) -j1 --no-print-directory flat-timing; flat=$$?; \
	$(MAKE) -j1 --no-print-directory -k check-final-tile check-final-top cell-mix-tile cell-mix-top \
	  cell-mix-block spares-tile spares-top tile-clock-pins dft-checks ir-shift-tile ir-shift-top; \
	test $$flat = 0 -a $$? = 0

# A failing sign-off run or check does not stop the ones after it. Their exit
# codes are kept, and the target fails at the end if any was not 0. The top's
# sign-off run goes beside the project's checks. The SRAM clock count reads
# that run's activity, so it comes after it. The idle power, with power runs
# of both levels, and the metal-only trial, with a layout run of the top,
# come after it, because two top runs side by side
# ran out of memory on 47 GB (record "Release 1.3"). The hand-off views come
# last.
.PHONY: signoff-after
signoff-after:
	$(MAKE) --no-print-directory -k gating-count; echo $$? > $(BUILD)/signoff_gating.status
	$(MAKE) --no-print-directory -k idle-power idle-power-fault; echo $$? > $(BUILD)/signoff_idle.status
	{ $(MAKE) --no-print-directory -k metal-eco-trial metal-eco-trial-fault && \
	  $(MAKE) --no-print-directory -k eco-paths eco-paths-fault; }; echo $$? > $(BUILD)/signoff_eco_trial.status
	$(MAKE) --no-print-directory handoff; echo $$? > $(BUILD)/signoff_handoff.status

signoff:
	rm -f $(BUILD)/signoff_*.status
	$(MAKE) --no-print-directory final-tile views-tile abstract-tile
	$(MAKE) --no-print-directory -k -j 2 signoff-tile-run final-top; echo $$? > $(BUILD)/signoff_tile.status
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory -k -j 2 signoff-top-run signoff-checks; echo $$? > $(BUILD)/signoff_top.status
	$(MAKE) --no-print-directory signoff-after
	cat $(BUILD)/signoff_*.status
	! grep -qv '^0$$' $(BUILD)/signoff_*.status
