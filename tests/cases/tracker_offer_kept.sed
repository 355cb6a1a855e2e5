# Bad case for the retry-rotation case: a held reissue offer is kept across an accept in its bank
s/assign load     = !offer_valid_q\[b\] && |streams && !accepted;/assign load     = !offer_valid_q[b] \&\& |streams;/
s/end else if (offer_taken\[b\] || accepted) begin/end else if (offer_taken[b]) begin/
