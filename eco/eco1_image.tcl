# ==============================================================================
# eco1_image.tcl
# Picture of ECO 1's edit on the final database, for runs/images
# ==============================================================================
# The area around the new cells, with the new cells and the nets on their
# pins highlighted over the placement; the release's wires are left out of
# the picture. It starts the GUI itself, offscreen:
#   QT_QPA_PLATFORM=offscreen IMAGE_ODB=... IMAGE_FILE=... \
#       openroad -no_init eco/eco1_image.tcl

read_db $::env(IMAGE_ODB)
gui::show "source [file join [file dirname [info script]] eco1_image_gui.tcl]" false
