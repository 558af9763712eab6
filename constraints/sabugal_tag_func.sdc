set ::sdc_mode func
source constraints/sabugal_tag.sdc
