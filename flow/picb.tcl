# picb: settings that differ from pic's

# Floorplan
# pic's outline (PIC_DIE from the Makefile) and pic's band split, so that the
# macro rows and pins are pic's
set kept_band1_height 456.64

# Spare-cell clusters, their kinds and sites
set spare_plan [file join [file dirname [info script]] spare_clusters.txt]
