# Sourced by the slice's finish stage on the routed, filled design: laypnr's
# own checks of the wiring by metal alone and of the router's rules, whose
# count of violations goes to the log.
puts "finish: [check_wiring] wiring faults"
detailed_route -check_only
