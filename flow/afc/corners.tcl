# Top views by corner

# Read the kit's views of the given corners with the slice's abstract and its
# own timing view of each corner.
proc afc_read_top_corners {corners} {
  afc_read_corners $corners
  read_lef $::env(AFC_SLICE_LEF)
  foreach corner $corners {
    set file $::env(AFC_SLICE_VIEWS)/afc_slice_$corner.lib
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
}
