import pya

# GDS WITHOUT DATES
# The stream keeps its cells and shapes; the library and structure dates are written as zero.
layout = pya.Layout()
layout.read(input)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(output, options)
