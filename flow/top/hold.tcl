source $level_dir/queries.tcl
set kept_nets [keep_channel_nets hold]
