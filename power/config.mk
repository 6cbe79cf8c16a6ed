include $(dir $(lastword $(MAKEFILE_LIST)))../metal/config.mk

# clock tree
# The builder's buffers are sg13g2_buf_8 in place of sg13g2_buf_16: the tree
# step's clock power fell from 14.1 to 9.1 mW at full load with the same
# insertion delay (trials of release 1.4).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 200 -buf_list sg13g2_buf_8
