# Writes a GDS again with the writer's time stamps turned off, so that a rebuild of one layout gives the same bytes.
# The kit flow's stream-out (def2stream) writes the time of writing into the library header and into every
# structure header; nothing else in the layout changes here.
# Run as: klayout -zz -rd in_file=IN.gds -rd out_file=OUT.gds -r flow/gds_no_timestamp.py
import pya

layout = pya.Layout()
layout.read(in_file)  # noqa: F821 - set by klayout -rd
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.gds2_libname = "LIB"
layout.write(out_file, options)  # noqa: F821
print(f"{out_file}: {layout.cells()} cells, written without time stamps")  # noqa: F821
