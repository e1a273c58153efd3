# Settings come from the environment, and a check that cannot run fails.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts "$::check_name: FAIL cannot run: $message"
  exit 2
}

# Each timing session runs at this thread count.
set sta_threads 2
