foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
