# The database refuses to rewire or delete a dont_touch cell and to move a pin
# off a dont_touch net, so a case clears the flags for its edit and sets them
# again after it.
proc without_dont_touch {objects body} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $body
  foreach object $objects {
    $object setDoNotTouch 1
  }
}
