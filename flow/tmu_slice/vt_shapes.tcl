# outline and pin shapes of a master, to compare two flavours of a cell
proc shapes {master} {
  set result {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend result [list [$mterm getName] [lsort $boxes]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort -index 0 $result]]
}
