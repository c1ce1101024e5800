read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_db $::env(TRIAL_LINK_ODB)
write_abstract_lef -bloat_factor 0 $::env(TRIAL_EXACT_LEF)
