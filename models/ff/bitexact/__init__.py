# Bit-exact model of the final-fit image
