source flow/settings.tcl

proc require_environment {check_name variables} {
  foreach variable $variables {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      puts "FAIL $check_name: $variable is not set"
      exit 1
    }
  }
}
