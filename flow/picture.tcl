# Perdita-TXS layout picture

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $env(DEF)

# Draw the cells, macros and signal routing at 800 pixels wide, without the
# fill and the supply straps, which would hide the rest
save_image -width 800 -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE)
