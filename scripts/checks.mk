# the project's own checks of what sign-off does not measure
