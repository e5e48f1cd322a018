# Load enable of the held word taken from the asynchronous source reset
s/^\( *\)assign load = .*;$/\1assign load = source_rst_n \& ~request \& ~acknowledge_seen \& settled;/
