set ::sdc_mode shift
source constraints/sabugal_tag.sdc
