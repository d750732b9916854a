set rules $::env(HANDOFF_RULES)
set spef $::env(HANDOFF_SPEF)

# EXTRACTION MODELS
# The ASAP7 rules hold one model, so one SPEF serves the slow, typical and
# fast corners. Rules with more models would need an extraction for each,
# so they stop the run.
set handle [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $handle]]
close $handle
if {$models != 1} {
    utl::error FLW 950 "$rules holds $models extraction models; the hand-off writes one SPEF for exactly one"
}

# DATABASE
# The kit's RC file is in the Liberty's units, and it also sets the via
# resistances that the extraction reads.
foreach path $::env(HANDOFF_LIBERTY) { read_liberty $path }
read_db $::env(HANDOFF_DB)
source $::env(HANDOFF_RC)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
