# Floorplan settings that break the plan, for check_floorplan.py

# Channels too wide, a square die and a quarter-turned SRAM
export CHANNEL := 12.0
export MARGIN := 4.0
export STRIP := 43.2
export BAND := 10.8
export ASPECT := 1.0
export MACRO_ORIENTATIONS := R0 R90 MY
