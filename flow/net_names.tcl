# Net names

# Rename each net that shares its name with an instance
# A Verilog netlist declares both in one scope, so simulators and equivalence checks refuse it.
# insert_buffer gave the output lag's cells and nets one name each (route 1).
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set index 0
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
        incr index
        set new_name ${name}_net$index
    }
    $net rename $new_name
    incr renamed
}
puts "net_names: $renamed nets renamed apart from instances of the same name"
