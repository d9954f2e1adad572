# Steps and reports aim at sign-off's reading of timing: derates, crosstalk
# and port delays that follow the tree.  Our port delays are budgets in ps,
# not shares of the period, so they don't grow with a missed clock.
# laypnr keeps this in the database.
set_signoff_aim -ports 0
