Release 1.1's RTL on the credit-return ECO's bench

The bench, model and cases of the ECO's patches were built by the simulator
against release 1.1's RTL, and against RTL whose pick request is the due
vector alone, with these commands from the project root:

    make eco-crd-due-released-fails
    make eco-crd-due-request-fails

They were run with ECO_CRD_BUILD set to a build folder of their own. The
lines below do not depend on that folder.

Release 1.1's RTL, +test=cases +case=due_class_first. The first flit returns
class 0 (field byte 240 is 0x10, one credit of class 0) where the case
expects class 10 with its 64 credits (0x040a):

    BENCH FAIL case due_class_first: port 0 flit 0 byte 240 is 10, expected 0a
    eco: release 1.1's RTL fails the case due_class_first, as it must

Release 1.1's RTL, the same bench run by hand with +test=credits. The field check with
messages flowing fails on the arm of a class that alone is due:

    BENCH FAIL threshold: port 0 field at edge 4332 is 0016, 00c4 expected (pointer at cache.data, held io.posted:1 io.nonposted:1 io.completion:1 cache.request:12(due) cache.data:1 mem.request:1 mem.request_data:1 mem.back_invalidate:1)

RTL whose request is the due vector alone, +test=credits. With none due it
returns nothing, and the check fails on the round-robin arm:

    BENCH FAIL threshold: port 0 field at edge 4244 is 000f, 0010 expected (pointer at io.posted, held io.posted:1 io.nonposted:1 io.completion:1 cache.request:1)
    eco: RTL that picks among the due classes alone fails the round-robin arm, as it must
