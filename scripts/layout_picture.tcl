# usage: PICTURE_DB=in.odb PICTURE_PNG=out.png openroad -no_init -exit scripts/layout_picture.tcl
# (QT_QPA_PLATFORM=offscreen on a machine without a display)
read_db $::env(PICTURE_DB)

set picture_script [file join [file dirname [info script]] layout_picture_view.tcl]
gui::show "source $picture_script" false
