# Writes runs/layout.png, or PDW_IMAGE_FILE, from the database named in PDW_IMAGE_DB.
read_db $::env(PDW_IMAGE_DB)
gui::show "source scripts/layout_view.tcl" false
