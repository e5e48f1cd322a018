# Load enable of the held word without the unsent term
s/^\( *\)assign load = .*;$/\1assign load = ~request \& ~acknowledge_seen \& ~resend;/
