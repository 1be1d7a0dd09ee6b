# Release outline for the grade's placement trial

# Keep the die and core of release 1.0's floorplan (the specification's
# outline, 452.844 x 114.480 um with two rows of margin), so that the trial
# places the new netlist on the standard outline rather than on one sized
# from its own cell area.
set ::env(DIE_AREA) "0 0 452.844 114.480"
set ::env(CORE_AREA) "0.540 0.540 452.304 113.940"
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA), the release's outline"
