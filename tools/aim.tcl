# The sign-off timer reads the slow corner with wire capacitance 12% over
# the extraction rules' nominal, which the router's timing does not. Late
# data are read 12% slower here, without crosstalk terms, and the port
# budgets stay fixed.
set_signoff_aim -share 1.12 -coupling 1 -ports 0
