# rb_slice clock tree

error "clock: the clock tree stage is not written yet"
