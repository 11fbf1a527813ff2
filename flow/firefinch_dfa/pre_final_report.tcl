# Net names for extraction

# Rename every net that shares its name with an instance. The SPEF names a net's inner
# nodes NET:N, which a reader takes for the pin N of an instance of that name.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from the instances of the same name"
