# Setup repair options of laypnr

# Resize only the cells of the paths that fail. Unasked, the repair sizes every cell together for slack
# and area, and after detailed routing it stopped with the wave map's port paths a few ps above 0.
set setup_repair_options {-few_cells}
