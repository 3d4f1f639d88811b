# Settings of the 1.4 GHz grade, by stage; the rest are those of flow/settings.tcl

# Power grid
# The grade draws more current through the same supply pins, so a second M9 pair stands
# between each two pairs of release 1.1, which keep their places.
set strap_split 2
