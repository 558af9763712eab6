set ::sdc_mode func
source constraints/tag_slice.sdc
