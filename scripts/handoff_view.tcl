# Flow view script on a chosen layout

# Keep the layout, output folder and thread count that make gives. The settings fix all three and the
# view scripts read the settings themselves, so a write trace puts each value back after them.
foreach {name value} [list layout_dir $::env(HANDOFF_LAYOUT) views_dir $::env(HANDOFF_DIR) \
    threads $::env(HANDOFF_THREADS)] {
  set ::$name $value
  trace add variable ::$name write [list apply {{value name args} {set ::$name $value}} $value]
}
source $::env(HANDOFF_SCRIPT)
