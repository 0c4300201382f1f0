# Hand-off view settings

# Return an environment setting that must be given
proc views_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views: $name is not set"
    }
    return $::env($name)
}

# Return a setting that names an input file, which must exist
proc views_input {name} {
    set path [views_setting $name]
    if {![file isfile $path]} {
        error "views: $name file $path not found"
    }
    return $path
}
