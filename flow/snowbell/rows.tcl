# Rows of snowbell

# Row pieces shorter than the TopMetal1 strap pitch are dropped. Such pieces lie between a
# partition and a bank column, hold no cell because of the keep-outs there, and would leave
# Metal1 rails that no strap reaches (PDN-0179).
cut_rows -row_min_width 60.0

# Rows stay inside the pool column
# The plain channels between the partitions carry the west pins' nets to the pool, and their
# TopMetal1 straps would close tracks there with via stacks, so they hold no rows.
set block [ord::get_db_block]
set partition_width [[[ord::get_db] findMaster chan_group] getWidth]
set core [$block getCoreArea]
set pool_left [expr {[$core xMin] + $partition_width}]
set pool_right [expr {[$core xMax] - $partition_width}]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $pool_left && [$box xMax] <= $pool_right} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set first [expr {max([$box xMin], $pool_left + ([$box xMin] - $pool_left) % $site_width)}]
  set last [expr {min([$box xMax], $pool_right)}]
  set sites [expr {($last - $first) / $site_width}]
  odb::dbRow_destroy $row
  incr trimmed
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $sites $site_width
  }
}
puts "rows: $trimmed rows trimmed to the pool column"
