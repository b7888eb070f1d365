# Sign-off holds every driver to 300 fF, below the Liberty limits of the larger cells, so every
# repair works to DRIVER_MAX_CAP. Each stage writes the limit into the constraints that the next reads.
set_max_capacitance $::env(DRIVER_MAX_CAP) [current_design]
