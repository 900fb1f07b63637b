# bottom rows
# Their ground rail would lie on the south edge of the die, where no via from the straps can
# reach it, so the lowest row is left out of the spine and the channels.
set block [ord::get_db_block]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] <= [[$block getDieArea] yMin]} {
    odb::dbRow_destroy $row
  }
}
