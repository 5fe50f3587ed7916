# Included by the top Makefile, which gives TOP, BUILD, KLAYOUT and THREADS.

DENSITY_CHECK := python3 scripts/check_density.py --top $(TOP) --klayout $(KLAYOUT) --threads $(THREADS)

# The scratch copy keeps every cell but the fill, so only the fill's share of the density is taken away.
STRIP_FILL := import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	fill = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(sys.argv[3])]; \
	fill or sys.exit("no fill cells named " + sys.argv[3] + "*"); layout.delete_cells(fill); layout.write(sys.argv[2]); \
	print(len(fill), "fill cells removed")

.PHONY: check-density check-density-bad

# The GDS is not a prerequisite, because a missing one must fail the check rather than start the layout flow.
check-density:
	mkdir -p $(BUILD)/checks/density
	$(DENSITY_CHECK) --gds $(BUILD)/$(TOP).gds --out $(BUILD)/checks/density > $(BUILD)/checks/density/check.log; \
		status=$$?; cat $(BUILD)/checks/density/check.log; test $$status -eq 0

# the layout without its fill must fail the global Metal5 minimum
check-density-bad:
	mkdir -p $(BUILD)/checks/density_bad
	python3 -c '$(STRIP_FILL)' $(BUILD)/$(TOP).gds $(BUILD)/checks/density_bad/unfilled.gds $(TOP)_fill_
	$(DENSITY_CHECK) --gds $(BUILD)/checks/density_bad/unfilled.gds --out $(BUILD)/checks/density_bad \
		> $(BUILD)/checks/density_bad/check.log; status=$$?; cat $(BUILD)/checks/density_bad/check.log; test $$status -ne 0
	grep -q '^FAIL density: M5.j ' $(BUILD)/checks/density_bad/check.log
