# ------------------------------------------------------------------
# eco_extract.tcl    Parasitics of a routed database, in a session apart
# ------------------------------------------------------------------

# After extraction in the same session, the detailed router read a
# routed wire as non-orthogonal and stopped (DRT-1010, route-10 trial on
# route-9's database), while the database read fresh routed past it.
# The ECO sessions therefore take their parasitics from this session,
# which writes SPEF and no database.
# ECO_DB is the database, ECO_STAGE the files' prefix.

source flow/config.tcl
set_thread_count $thread_count

read_db $::env(ECO_DB)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal

# The kit's pattern rules at nominal process, scaled by 1.12 for the
# slow corner and by 0.88 for the fast one. Sign-off scales only the
# capacitance; scaling the resistance too is kept as setup margin.
foreach corner $corners {
  set scale $rc_scale($corner)
  extract_parasitics -ext_model_file $rules
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  write_spef $build_dir/$::env(ECO_STAGE)_$corner.spef
}
