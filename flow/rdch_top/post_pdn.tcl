# rdch_top power grid clean-up

# Remove the obstructions that kept the top's M6 and M7 straps off the partitions
foreach obstruction $::rdch_pdn_obstructions {
    odb::dbObstruction_destroy $obstruction
}
