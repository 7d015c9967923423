# Settings of the 900 MHz grade, read after flow/settings.tcl and
# flow/settings_route.tcl where a stage reads them. Only what differs from
# release 1.0 stands here, each with the run that showed the need.
