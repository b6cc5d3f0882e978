set kit $::env(PLATFORM_COPY)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $kit/lef/fakeram_256x64.lef
read_def $::env(DEF_FILE)

# CELLS AND MACROS
# Wires are left out: at the scale of the whole block the header bus and the supply
# straps would cover everything else. The detailed view keeps cells drawn when they are
# only a few pixels wide.
set view "
    gui::fit
    gui::set_display_controls {*} visible false
    gui::set_display_controls {Instances/*} visible true
    gui::set_display_controls {Instances/Physical/*} visible false
    gui::set_display_controls {Shape Types/*} visible true
    gui::set_display_controls {Misc/Scale bar} visible true
    gui::set_display_controls {Misc/Detailed view} visible true
    save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
"
gui::show $view false
