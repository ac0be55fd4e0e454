# -----------------------------------------------------------------------------
# stream_check.py : cross-check of written streams with the brotli package
# -----------------------------------------------------------------------------
import brotli


def check_stream(stream, data, expect="equal", ignore=None):
    """Decodes stream with the brotli package. expect is "equal" (the input
    comes back), "differs" (a valid stream that decodes to other data) or
    "rejected" (the package finds the stream invalid). Bytes in the range
    ignore (the output of a dictionary reference) are not compared. Returns
    the outcome word and raises AssertionError when it is not the expected
    one."""
    data = bytearray(data)
    try:
        output = bytearray(brotli.decompress(stream))
    except brotli.error:
        outcome = "rejected"
    else:
        if ignore and len(output) == len(data):
            output[ignore[0]:ignore[1]] = data[ignore[0]:ignore[1]]
        outcome = "equal" if output == data else "differs"
    if outcome != expect:
        raise AssertionError(f"brotli package: stream {outcome}, expected {expect}")
    return outcome


def decompress(stream):
    """Output of the brotli package for a stream."""
    return brotli.decompress(stream)


def compress(data, quality, window_bits):
    """Stream of the brotli package's own encoder, for decoder tests."""
    return brotli.compress(bytes(data), quality=quality, lgwin=window_bits)
