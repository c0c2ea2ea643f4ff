# Supply connection

# Tie the supplies of cells added since the last connection. ORFS runs
# global_connect only in its final report.
global_connect
