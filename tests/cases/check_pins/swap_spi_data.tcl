# Bad input for check_pins.py: spi_mosi and spi_miso trade places on the south side, each pad
# cell with its bond pad

read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach prefix {"" IO_BOND_} {
  set mosi [$block findInst ${prefix}u_pad_spi_mosi]
  set miso [$block findInst ${prefix}u_pad_spi_miso]
  set status [$mosi getPlacementStatus]
  set mosi_location [$mosi getLocation]
  $mosi setPlacementStatus PLACED
  $miso setPlacementStatus PLACED
  $mosi setLocation {*}[$miso getLocation]
  $miso setLocation {*}$mosi_location
  $mosi setPlacementStatus $status
  $miso setPlacementStatus $status
}

write_db $::env(OUTPUT)
