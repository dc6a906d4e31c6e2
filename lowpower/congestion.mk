# CONGESTION MAP
# Usage against capacity of each gcell, read from the global route database
# of the build in B. The map is named after the build folder, such as
# doc/txpc_compact_congestion.png for build/txpc_compact. The target reads
# the database as it stands and never rebuilds it.
.PHONY: congestion-map
CONGESTION_DB = $(B)/global_route.odb
CONGESTION_DIR = $(B)/congestion
CONGESTION_MAP = doc/$(notdir $(B))_congestion.png

congestion-map: lowpower/congestion_grid.tcl lowpower/congestion_map.py
	@test -s $(CONGESTION_DB) || { echo "FAIL $(CONGESTION_DB) is missing, so run the layout of this build first"; exit 1; }
	@mkdir -p $(CONGESTION_DIR)
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_DIR=$(CONGESTION_DIR) $(CHECK_LAYOUT) lowpower/congestion_grid.tcl \
	  > $(CONGESTION_DIR)/grid.log 2>&1 || { tail -20 $(CONGESTION_DIR)/grid.log; exit 1; }
	QT_QPA_PLATFORM=offscreen python3 lowpower/congestion_map.py $(CONGESTION_DIR) $(CONGESTION_MAP) \
	  $(CONGESTION_DIR)/summary.txt $(CONGESTION_DB)
