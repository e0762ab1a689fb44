# a layout of the ECO with the cells that the ECO added highlighted
#   PICTURE_ODB=... PICTURE_CELLS=... PICTURE_OUT=....png [PICTURE_WIDTH=pixels, 360] openroad -gui -no_init -exit eco_picture.tcl
read_db $::env(PICTURE_ODB)

proc draw_picture {} {
    set block [ord::get_db_block]
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible false

    set source [open $::env(PICTURE_CELLS)]
    set count 0
    foreach name [split [string trim [read $source]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_picture: no cell $name"
        }
        gui::highlight_inst $name 0
        incr count
    }
    close $source
    puts "eco_picture: $count cells highlighted"
    set width 360
    if {[info exists ::env(PICTURE_WIDTH)]} {
        set width $::env(PICTURE_WIDTH)
    }
    save_image -width $width $::env(PICTURE_OUT)
}
gui::show draw_picture false
