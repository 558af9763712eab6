set ::sdc_mode shift
source constraints/tag_slice.sdc
