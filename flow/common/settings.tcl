# Make-style settings (KEY = VALUE, optionally exported) as a Tcl dict

proc read_settings {path} {
  set settings [dict create]
  set handle [open $path r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
  return $settings
}
