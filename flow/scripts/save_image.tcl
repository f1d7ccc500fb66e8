# Layout picture from DEF
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# Hide the supply grid so that the macros and cells show
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE_FILE)
puts "image: $::env(IMAGE_FILE)"
