# the partition's outline made square
set block [ord::get_db_block]
set die [$block getDieArea]
set square [odb::Rect]
$square init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]
$block setDieArea $square
