# Rebuild the power grid of a saved database with another grid script, to
# judge the grid before routing (see ir_trial.tcl). Signal wires stay, so the
# result is for analysis only.
#   IN_ODB=.../6_final.odb PDN_SCRIPT=flow/pdn.tcl MACRO_PLACE_HALO="1.0 1.0" OUT=build/trial/x \
#     laypnr -no_init -exit scripts/pdn_trial.tcl
read_db $::env(IN_ODB)
pdngen -ripup
source $::env(PDN_SCRIPT)
pdngen -failed_via_report $::env(OUT).failed_vias.rpt
write_def $::env(OUT).def
