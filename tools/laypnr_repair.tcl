# Sourced by the stages from the clock tree on, before their first repair.
# Every port keeps its buffer, which sign-off asks for, and where one path
# stays out of reach, setup repair goes on with the ends that can close.
# laypnr keeps these settings in the database.
set_opt_config -keep_port_buffers 1 -close_reachable 1
